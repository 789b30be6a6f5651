# the top at full-rate bypass traffic: its power and static IR drop come from
# the bypass_rate run instead of the workload, for the supply report of VDD
include = "signoff/ide_tx.toml"
name = "ide_tx_bypass"

[power]
workload = "+test=bypass_rate"
