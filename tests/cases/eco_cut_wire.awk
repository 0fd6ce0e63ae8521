# drops the first Metal4 segment of the net named by -v net=NAME, which
# leaves it open
$1 == "-" { inside = ($2 == net) }
inside && !cut && $1 == "NEW" && $2 == "Metal4" && /\) \(/ { cut = 1; next }
{ print }
