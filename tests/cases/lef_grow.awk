# Widens a LEF macro by the given amount in um, as an abstract written from
# another floorplan would be.
# usage: awk -v grow=UM -f lef_grow.awk IN.lef > OUT.lef

/^ *SIZE [0-9.]+ BY [0-9.]+ ;/ {
  sub(/SIZE [0-9.]+/, "SIZE " sprintf("%.2f", $2 + grow))
  grown++
}
{ print }

END {
  if (!grown) {
    print "the LEF has no SIZE" > "/dev/stderr"
    exit 3
  }
}
