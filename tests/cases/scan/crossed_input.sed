# The pin that scan_in[5] drives reads scan_in[6] instead, so chain 5 shifts chain 6's pattern.
s/(scan_in\[5\])/(scan_in[6])/
