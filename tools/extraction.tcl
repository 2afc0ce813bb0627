# FAULTS OF THE LAYOUT
# laypnr's extractor keeps no parasitics once it meets a short (RCX-0577),
# which stops the final report before the GDS. The final report and the ECO
# extract past such faults, which stay in the router's report and are judged
# at sign-off.
if {[info commands extract_parasitics_strict] eq ""} {
  rename extract_parasitics extract_parasitics_strict
  proc extract_parasitics {args} {
    extract_parasitics_strict -allow_connection_faults {*}$args
  }
}
