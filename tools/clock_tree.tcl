# SRAM BALANCE
# Once the SRAM clock pins hang on the register leaves, laypnr evens out the
# tree again within the same skew bound as the build.
repair_clock_tree -max_skew 40
