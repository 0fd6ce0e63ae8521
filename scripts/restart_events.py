"""Writes runs/restart.rst from a log of the bench's restart run with the
trace modules tb/restart_trace.sv and tb/reset_trace.sv bound in.

usage: restart_events.py LOG COMMIT PERIOD_NS > runs/restart.rst

PERIOD_NS is the core period of the run. The port clocks of the bench's
restart test stand at fixed places in the port range (1.0, 0.7, 0.0 and 1.0
for ports 0 to 3, where 0 is 100 MHz and 1 the core rate), from which their
periods follow as the bench computes them.
"""

import math
import re
import sys

TRACE = re.compile(r"^TRACE ([\d.]+) \S*?(u_port(\d)|u_reset_trace)\S* core (\d+) (port|cfg) (\d+) (\w+)$")
NOTE = re.compile(r"^NOTE at ([\d.]+) ns: (.*)$")
STOP = re.compile(r"^port_clk(\d) stops for (\d+) core cycles$")
TRAINING = re.compile(r"^port (\d) lane \d: first training word (\d+) port-clock edges after the restart \((\S+),")
# the restart test's places of the port clocks in the port range, and the
# slowest port clock (100 MHz), as the bench gives them
PORT_PLACES = (1.0, 0.7, 0.0, 1.0)
SLOWEST_PORT_PS = 10000
SOFT = re.compile(r"^SOFT_RESET of port (\d)$")


class Event:
    def __init__(self, time, core, count, name):
        self.time = time
        self.core = core
        self.count = count
        self.name = name


def read(path):
    ports = {}
    top = []
    notes = []
    result = {}
    for line in open(path):
        line = line.rstrip("\n")
        match = TRACE.match(line)
        if match:
            time, _, port, core, _, count, name = match.groups()
            event = Event(float(time), int(core), int(count), name)
            (top if port is None else ports.setdefault(int(port), [])).append(event)
            continue
        match = NOTE.match(line)
        if match:
            notes.append((float(match.group(1)), match.group(2)))
            continue
        if line.startswith("FIGURE ") or line.startswith("BENCH ") or line.startswith("NOTE words"):
            result[line.split()[0] + " " + line.split()[1]] = line
    for events in ports.values():
        events.sort(key=lambda event: event.time)
    top.sort(key=lambda event: event.time)
    return ports, top, notes, result


def first(events, name, after, before=float("inf")):
    for event in events:
        if event.name == name and after <= event.time < before:
            return event
    return None


def stops(ports, notes):
    found = []
    requests = [(time, int(m.group(1)), int(m.group(2))) for time, text in notes for m in [STOP.match(text)] if m]
    for index, (time, port, cycles) in enumerate(requests):
        events = ports[port]
        following = [t for t, p, _ in requests[index + 1:] if p == port]
        limit = following[0] if following else float("inf")
        back = first(events, "port_clk_returns", time, limit)
        if back is None:
            sys.exit(f"the stop of port_clk{port} at {time} ns has no return in the log")
        last = [event for event in events if event.name == "port_clk_last_edge" and event.time <= back.time][-1]
        window = (last.time, limit)
        trainings = [(int(m.group(2)), m.group(3)) for t, text in notes for m in [TRAINING.match(text)]
                     if m and int(m.group(1)) == port and window[0] <= t < window[1]]
        asserted = first(events, "port_reset_asserted", *window)
        found.append({
            "port": port,
            "cycles": cycles,
            "last": last,
            "back": back,
            "detected": first(events, "clock_stopped_set", *window),
            "asserted": asserted,
            "released": first(events, "port_reset_released", asserted.time, limit) if asserted else None,
            "domain": first(events, "port_domain_released", back.time, limit),
            "link": first(events, "link_up_set", back.time, limit),
            "cleared": first(events, "clock_stopped_clear", back.time, limit),
            "edges": max(edge for edge, _ in trainings) if trainings else None,
            "coding": trainings[0][1] if trainings else None,
        })
    return found


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines)


def edge_after(event, start):
    return "" if event is None else str(event.count - start.count + 1)


def one_restart(stop):
    last, back = stop["last"], stop["back"]
    rows = []
    items = [
        (last, "last rising edge of ``port_clk{p}`` before the stop"),
        (stop["detected"], "stop detector sets ``CLOCK_STOPPED``"),
        (stop["asserted"], "port reset asserted, ``link_up`` falls"),
        (stop["released"], "port reset released, clock still stopped"),
        (back, "first rising edge of the returning clock"),
        (stop["domain"], "port domain leaves reset"),
        (stop["cleared"], "``CLOCK_STOPPED`` clears"),
        (stop["link"], "``link_up`` rises"),
    ]
    for event, text in items:
        if event is None:
            continue
        port_edge = edge_after(event, back) if event.time >= back.time else ""
        rows.append([text.format(p=stop["port"]), f"{event.time:.3f}", str(event.core - last.core), port_edge])
    rows.sort(key=lambda row: float(row[1]))
    rows.append([f"first training word on all four lanes ({stop['coding']}, DESKEW 79)", "", "", str(stop["edges"])])
    return table(["Event", "Time (ns)", "``core_clk`` edges after the last port edge",
                  "Port-clock edge, the returning one counted 1"], rows)


def spread(values, form):
    if not values:
        return ""
    low, high = min(values), max(values)
    return form.format(low) if form.format(low) == form.format(high) else f"{form.format(low)} to {form.format(high)}"


def stop_rows(found):
    # stops with the same figures share a row
    groups = {}
    for stop in found:
        last, back = stop["last"], stop["back"]
        restarted = stop["asserted"] is not None
        released = stop["released"]
        key = (
            stop["cycles"],
            "restart" if restarted else "pause",
            str(stop["detected"].core - last.core) if stop["detected"] else "",
            str(released.core - stop["asserted"].core) if restarted and released else "",
            str(back.core - released.core) if restarted and released else "",
            edge_after(stop["domain"], back) if restarted else "",
            f"{stop['edges']} ({stop['coding']})" if restarted and stop["edges"] is not None else "",
        )
        group = groups.setdefault(key, {"ports": [], "off": [], "link": []})
        group["ports"].append(stop["port"])
        group["off"].append(back.time - last.time)
        if restarted and stop["link"] is not None:
            group["link"].append(int(edge_after(stop["link"], back)))
    rows = []
    for key, group in groups.items():
        ports = f"{', '.join(str(port) for port in sorted(set(group['ports'])))} ({len(group['ports'])})"
        rows.append([ports, str(key[0]), spread(group["off"], "{:.1f}"), *key[1:6], spread(group["link"], "{}"), key[6]])
    return table(["Ports (stops)", "Stop asked (cycles)", "Off time (ns)", "Outcome",
                  "Detector (cycles after the last edge)", "Port reset (cycles)",
                  "Reset released before the clock returned (cycles)", "Port domain out of reset (edge)",
                  "``link_up`` (edge)", "First training word (edges)"], rows)


def chip_reset(ports, top):
    asserted = first(top, "rst_n_asserted", 0.5)
    released = first(top, "rst_n_released", asserted.time)
    rows = [["``rst_n`` asserted", f"{asserted.time:.3f}", "", ""],
            ["``rst_n`` released", f"{released.time:.3f}", "0", ""]]
    for name, text in (("core_domain_released", "``core_clk`` domain of the top leaves reset"),
                       ("cfg_clk_first_edge", "first rising edge of ``cfg_clk``"),
                       ("cfg_domain_released", "``cfg_clk`` domain leaves reset, AXI4-Lite may answer")):
        event = first(top, name, released.time)
        rows.append([text, f"{event.time:.3f}", str(event.core - released.core), ""])
    for port in sorted(ports):
        start = first(ports[port], "rst_n_released", released.time - 0.001)
        for name, text in (("port_domain_released", f"port {port} domain leaves reset"),
                           ("link_up_set", f"``link_up`` of port {port} rises")):
            event = first(ports[port], name, released.time)
            rows.append([text, f"{event.time:.3f}", str(event.core - released.core), str(event.count - start.count)])
    rows.sort(key=lambda row: float(row[1]))
    length = released.core - asserted.core
    return length, table(["Event", "Time (ns)", "``core_clk`` edges after the release",
                          "Port-clock edges after the release"], rows)


def soft_resets(ports, notes):
    rows = []
    for time, text in notes:
        match = SOFT.match(text)
        if not match:
            continue
        port = int(match.group(1))
        events = ports[port]
        asserted = first(events, "port_reset_asserted", time)
        released = first(events, "port_reset_released", asserted.time)
        domain = first(events, "port_domain_released", released.time)
        link = first(events, "link_up_set", released.time)
        rows.append([f"{time:.3f}", str(port), str(released.core - asserted.core),
                     str(domain.count - released.count), str(link.core - released.core)])
    return table(["Write seen by the bench (ns)", "Port", "Port reset (``core_clk`` cycles)",
                  "Port domain out of reset (port-clock edges after the release)",
                  "``link_up`` (``core_clk`` edges after the release)"], rows)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    ports, top, notes, result = read(sys.argv[1])
    commit = sys.argv[2]
    if "BENCH PASS" not in result:
        sys.exit(f"{sys.argv[1]}: the run did not pass the bench")
    found = stops(ports, notes)
    certain = [stop for stop in found if stop["cycles"] >= 32]
    if not certain or any(stop["asserted"] is None for stop in certain):
        sys.exit(f"{sys.argv[1]}: no restart from a stop of 32 cycles or more, or one without a port reset")
    length, reset_table = chip_reset(ports, top)
    figure = result.get("FIGURE restart_edges_max", "FIGURE restart_edges_max none").split()[-1]
    words = result.get("NOTE words", "").replace("NOTE ", "")

    print("Restart record")
    print("==============")
    print()
    print(f"This record is written by ``scripts/restart_events.py`` (``make restart-record``) from one run of "
          f"the testbench's ``restart`` test on the RTL of commit {commit}, simulated by the project's simulator "
          f"with seed 1. The trace modules ``tb/restart_trace.sv`` and ``tb/reset_trace.sv`` were bound into "
          f"the design for the run. They only print, and the bench passed as it does without them "
          f"(BENCH PASS, {words}, ``restart_edges_max`` {figure}).")
    print()
    core_ps = round(float(sys.argv[3]) * 1000)
    ports_ps = [math.floor(SLOWEST_PORT_PS - place * (SLOWEST_PORT_PS - core_ps) + 0.5) for place in PORT_PLACES]
    print(f"``core_clk`` runs at {core_ps / 1000:.3f} ns. The port clocks run at "
          f"{', '.join(f'{ps / 1000:.3f}' for ps in ports_ps[:-1])} and {ports_ps[-1] / 1000:.3f} ns for ports 0 to 3, "
          "and every lane has a deskew of 79 UI.")
    print()
    print("One restart")
    print("-----------")
    print()
    print(f"The first stop of the run, of ``port_clk{certain[0]['port']}`` for {certain[0]['cycles']} cycles, "
          "while the other three ports send.")
    print()
    print(one_restart(certain[0]))
    print()
    print("Every stop")
    print("----------")
    print()
    print("Edges of the returning clock are counted from the first one, counted 1. A restart from a stop of 32 "
          "cycles or more is held to 12 edges by the bench. The stops of 13 to 31 cycles may pause or "
          "restart the port.")
    print()
    print(stop_rows(found))
    print()
    print("Chip reset")
    print("----------")
    print()
    print(f"The bench holds ``rst_n`` low for {length} ``core_clk`` edges and releases it between two edges.")
    print()
    print(reset_table)
    print()
    print("SOFT_RESET")
    print("----------")
    print()
    print(soft_resets(ports, notes))
    print()
    print("Not traced")
    print("----------")
    print()
    print("The trace names registers inside the RTL, so it runs on the RTL only. The same test on the final "
          "netlists of both levels is run by the sign-off command's bench check, which reports the figure and "
          "no event times.")


main()
