# The register file's acknowledge cleared by the core reset again, as in release 1.1
s/^\(    if (\)!req_sync\() begin\)$/\1!req_sync || reset\2/
