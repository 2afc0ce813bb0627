# Moves the placed instance _105206_ one site (54 nm) east in a DEF.
/^ *- _105206_ /s/( 114696 77760 )/( 114750 77760 )/
