# Deletes the M6-M7 via at ( 120976 65724 ) from the special net VDD in a DEF.
/^ *- VDD /,/;$/{
/^ *NEW M6 0 + SHAPE STRIPE ( 120976 65724 ) via6_7_544_288_4_7_78_78$/d
}
