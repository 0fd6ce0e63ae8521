Q1: the 512-word top on the shared sources
==========================================

From commit ae9a6a0 one set of sources builds both tops. ``rtl/squilla_pkg.sv`` sets ``VEC_DEPTH`` under the derivative's define, the top module takes the configuration's name, and ``vec_mem`` adds its upper bank, multiplexer and select only when ``VEC_DEPTH`` is 1,024. With no define the wrapper keeps its one macro under its old name, ``u_sram``, and its new ``rst_n`` input has no load.

Two checks were run on ``squilla_fmt`` at commit 8192f36 from the release 2.1 build folder:

- ``make layout-digests`` resynthesized both levels, whose source stamps had changed, and stopped there, because each synthesized netlist came out with the same content. Both final DEFs equal ``runs/layouts.sha256``, so P8 and T11 are the layouts of release 2.1.
- ``make equivalence-release`` proves the synthesized netlist of the top (SHA-256 f24cff5e7d34...) equal to the RTL of release 2.1, commit 447bd05, read from the repository's history. The checker ran in the replace mode of the CI check, with ``scan_en`` held at 0, from a reset, and with the eight black boxes (four partitions, four vector memories) compared at their pins.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   release 447bd05, netlist f24cff5e7d34, exit 0

``make equivalence-release-case`` applies ``tests/cases/equiv_release_config.patch`` to the release's copy, which makes its ``CONFIG`` read 0x00000A44, and the same proof then ends ``NOT-EQUIVALENT (exit 1)``.

The top's bench passed its 12 runs on the shared sources (sign-off ``--only design,bench`` of ``squilla_fmt``, lane rate 4.6003 Gb/s, restart bound 9 edges).
