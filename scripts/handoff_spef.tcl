read_db $::env(HANDOFF_DATABASE)

# Cut resistances in ohms, as sign-off's extraction sets them. The
# technology LEF's own values are lower, and the hand-off parasitics must
# read as sign-off's do.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
