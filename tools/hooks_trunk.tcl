source tools/hooks.tcl

# ESTIMATES FROM THE EXTRACTION RULES
# The tool's estimates take the extraction rules into account only once the rules are read, and
# until then use the platform's layer values alone.
proc estimate_from_rules {rules} {
  set_extraction_rules_file $rules
}
