# the first spare marked used is marked unused
BEGIN { FS = OFS = "," }
$7 == "yes" && !done { $7 = "no"; done = 1 }
{ print }
END { if (!done) exit 3 }
