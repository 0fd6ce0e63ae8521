# Renames one pin of a Liberty view, as a view written from a netlist with
# another port name would have it.
# usage: awk -v pin=NAME -f liberty_rename_pin.awk IN.lib > OUT.lib

$0 ~ "pin\\(\"" pin "\"\\)" {
  sub("pin\\(\"" pin "\"\\)", "pin(\"" pin "_renamed\")")
  renamed++
}
{ print }

END {
  if (!renamed) {
    print "the Liberty view has no pin " pin > "/dev/stderr"
    exit 3
  }
}
