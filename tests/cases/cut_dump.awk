# Keeps the header and the first half of the value changes of a VCD dump,
# ending before a time step, as a simulation that stopped early leaves it.
# usage: awk -f cut_dump.awk DUMP DUMP > CUT

FNR == NR {
  if (!body && /^#[0-9]/) {
    body = FNR
  }
  lines = FNR
  next
}
FNR > body + (lines - body) / 2 && /^#[0-9]/ {
  exit
}
{ print }

END {
  if (!body) {
    print "the dump has no time steps" > "/dev/stderr"
    exit 3
  }
}
