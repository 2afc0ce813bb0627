# Moves one input of a used spare to another net in a patched Verilog
# netlist: spare_c26_nand0/A from net29470 (active) to net29469 (!active) in
# the design after the change, spare_c00_nand0/B from rst_n to din in the
# patched fixture (spare_fixture_used.v).
/^ *[A-Za-z0-9_]* \\\?spare_c26_nand0 /{
:design
/;/!{
N
b design
}
s/\.A( *net29470 *)/.A(net29469)/
}
/^ *[A-Za-z0-9_]* \\\?spare_c00_nand0 /{
:fixture
/;/!{
N
b fixture
}
s/\.B( *rst_n *)/.B(din)/
}
