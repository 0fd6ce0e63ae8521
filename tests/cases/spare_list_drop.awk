# the first high tie of the list is left out
BEGIN { FS = "," }
$3 == "sg13g2_tiehi" && !done { done = 1; next }
{ print }
END { if (!done) exit 3 }
