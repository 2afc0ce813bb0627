# Leaves one input of a used spare on its cluster's tie net in a patched
# Verilog netlist: spare_c26_nand0/A on spare_c26_low instead of net29470 in
# the design after the change, spare_c00_nand0/B on spare_c00_low instead of
# rst_n in the patched fixture (spare_fixture_used.v).
/^ *[A-Za-z0-9_]* \\\?spare_c26_nand0 /{
:design
/;/!{
N
b design
}
s/\.A( *net29470 *)/.A(spare_c26_low)/
}
/^ *[A-Za-z0-9_]* \\\?spare_c00_nand0 /{
:fixture
/;/!{
N
b fixture
}
s/\.B( *rst_n *)/.B(spare_c00_low)/
}
