# Drops the parasitics of every clock tree net (clknet_*) from a SPEF, as an
# extraction that stopped short of them would.
# usage: awk -f spef_drop_clock_nets.awk IN.spef > OUT.spef

/^\*NAME_MAP/ {
  in_map = 1
}
in_map && /^\*(PORTS|D_NET)/ {
  in_map = 0
}
in_map && /^\*[0-9]+ / {
  name[$1] = $2
}

/^\*D_NET / {
  skip = name[$2] ~ /^clknet_/ || $2 ~ /^clknet_/
  dropped += skip
}
skip {
  if ($1 == "*END") {
    skip = 0
  }
  next
}
{ print }

END {
  if (!dropped) {
    print "the SPEF has no clock tree net to drop" > "/dev/stderr"
    exit 3
  }
}
