# The flip-flop behind al_ready loses its reset and holds its own output, so it stays unknown.
s{(\\u_ingress\.al_ready\$_DFF_PP0_\s+\(\.Q\(([^)]+)\),.*?\.RESET_B\()[^)]+(\),.*?\.D\()[^)]+(\))}{$1 . "1'b1" . $3 . $2 . $4}se;
