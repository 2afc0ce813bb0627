# Moves the M5 wire of the control_enable flop's input net (_045161_, outside the patch) one M5 track east in a DEF.
/^ *- _045161_ /,/;$/{
s/^\( *\)NEW M5 ( 116988 40188 ) ( \* 71772 )$/\1NEW M5 ( 117036 40188 ) ( * 71772 )/
}
