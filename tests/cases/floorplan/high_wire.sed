# the Metal2 segment of out_valid drawn on TopMetal1, above the partition's signal layers
/^ *- out_valid /,/;$/s/NEW Metal2 (\( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)) *$/NEW TopMetal1 \1/
