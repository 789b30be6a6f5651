upf_version 2.0

# power domains
# Everything but the engine stays on the always-on supply, with the clamps,
# the engine clock gate and the sequencer.
create_power_domain TOP
create_power_domain ENGINE -elements {engine}

# supply ports and nets
create_supply_port VDD -domain TOP -direction in
create_supply_port VDD_SW -domain TOP -direction in
create_supply_port VSS -domain TOP -direction in
create_supply_net VDD -domain TOP
create_supply_net VDD_SW -domain TOP
create_supply_net VSS -domain TOP
create_supply_net VDD_SW -domain ENGINE -reuse
create_supply_net VSS -domain ENGINE -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net ENGINE -primary_power_net VDD_SW -primary_ground_net VSS

# VDD_SW is cut by a load switch on the board, so the block holds no power
# switch and VDD_SW enters as a supply port like VDD.

# isolation
# The clamps already stand in the RTL as engine_clamp, an sg13g2_and2_1 on
# every engine output, on VDD in the top, which clamp_enable low forces to 0.
# No isolation cell is to be inserted or mapped.
set_isolation engine_outputs -domain ENGINE -applies_to outputs -clamp_value 0 -isolation_signal clamp_enable -isolation_sense low -location parent

# supply states, 1.08 to 1.32 V as the slow and fast corners
add_port_state VDD -state {on 1.08 1.20 1.32}
add_port_state VDD_SW -state {on 1.08 1.20 1.32} -state {off off}
add_port_state VSS -state {ground 0.0}

# power states
create_pst ide_tx_states -supplies {VDD VDD_SW VSS}
add_pst_state engine_on -pst ide_tx_states -state {on on ground}
add_pst_state engine_off -pst ide_tx_states -state {on off ground}
