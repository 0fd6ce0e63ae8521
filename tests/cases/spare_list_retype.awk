# the first NAND gate of the list is listed as a NOR gate
BEGIN { FS = OFS = "," }
$3 == "sg13g2_nand2_1" && !done { $3 = "sg13g2_nor2_1"; done = 1 }
{ print }
END { if (!done) exit 3 }
