# Moves the entry flop of hdr_in[300] from its band at the west core edge to
# the middle of the block, in a placed or routed DEF.
s/^\( *- u_hdr\.entry_q\\\[300\\\]\$_DFF_P_ SDFHx[0-9]*_ASAP7_75t_[RLS]* + \(PLACED\|FIXED\) ( \)[0-9]* /\1118800 /
