# Turns bank 0 to face west, away from its own pipeline, in a placed DEF.
s/^\( *- g_bank\\\[0\\\]\.u_bank\.u_ram\.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) FN /\1 N /
