# One spare flop becomes the kit's sg13g2_sdfrbp_1, which has a model in the
# kit but no delayed model in tb/cells.
s/^ sg13g2_sdfrbpq_1 spare_0_sdfrbpq_1_0 (/ sg13g2_sdfrbp_1 spare_0_sdfrbpq_1_0 (/
