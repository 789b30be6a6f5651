# wire and via values, and extraction rules, of the kit's flow
source $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules

