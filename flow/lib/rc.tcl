# wire and via values, and extraction rules, of the kit's flow
source $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules


# Longest wire that the repairs before routing leave without a buffer. One
# net of the engine, six loads on 5 mm of wire (1 pF), reached 4.45 ns of
# slew at sign-off against a limit of 2.5 ns, where the flow's estimate had
# passed it.
set max_wire_length 1000
