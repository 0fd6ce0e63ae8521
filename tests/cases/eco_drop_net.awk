# drops the NETS entry of the net named by -v net=NAME
$1 == "-" && $2 == net { dropping = 1 }
dropping && /;[ \t]*$/ { dropping = 0; next }
!dropping { print }
