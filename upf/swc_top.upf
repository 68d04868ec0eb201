# Compare core power intent

upf_version 2.1

# Supply ports and nets
# VDD_SW is switched off-chip by the tester card on pwr_req and reported on
# pwr_good, so the block has no power switch and the port state is set outside.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SWITCHED -function {power VDD_SW} -function {ground VSS}

# Power domains
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3} -supply {primary SS_SWITCHED}

# Connect the hardened slices' own supply pins
connect_supply_net VDD_SW -ports {u_slice0/VDD_SW u_slice1/VDD_SW u_slice2/VDD_SW u_slice3/VDD_SW}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS}

# Port states and power state table
add_port_state VDD -state {ON 1.08 1.20 1.32}
add_port_state VDD_SW -state {ON 1.08 1.20 1.32} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_SWC -supplies {VDD VDD_SW VSS}
add_pst_state SLICES_ON -pst PST_SWC -state {ON ON GND}
add_pst_state SLICES_OFF -pst PST_SWC -state {ON OFF GND}

# Isolation of the slice outputs, in the top on VDD
# The clamps already exist in the RTL as ordinary sg13g2_and2_1 and
# sg13g2_or2_1 cells behind swc_clamp, and upf/clamp_list.csv names each cell.
# These strategies describe those cells, so no tool may insert others.
# Each slice has one isolation register at its south clamps (tg_code) and one
# at its north clamps (every other output). A register at 1 clamps.
# The clamps do not take the registers directly. swc_top gates each register
# with test_mode, and the clamps take the gated nets clamp_south[s] =
# isolate_south[s] & ~test_mode and clamp_north[s] = isolate_north[s] &
# ~test_mode, so test_mode = 1 holds every clamp open and scan never clamps a
# slice chain. test_mode also holds pwr_req at 1, so the card keeps VDD_SW on
# whenever the gating opens the clamps. The registers are named as isolation signals
# because they keep their names through synthesis and layout and the gated
# nets do not. set_isolation takes a single net as its signal and has no
# option for a qualifier, so the gating is stated here only.
foreach slice {0 1 2 3} {
    set_isolation ISO_SLICE${slice}_SOUTH -domain PD_SLICE \
        -elements [list u_slice${slice}/tg_code] \
        -applies_to outputs \
        -clamp_value 0 \
        -isolation_signal "isolate_south\[$slice\]" -isolation_sense high \
        -isolation_supply SS_AON \
        -location parent

    set_isolation ISO_SLICE${slice}_NORTH -domain PD_SLICE \
        -elements [list u_slice${slice}/fail u_slice${slice}/reg_ready u_slice${slice}/reg_rdata \
            u_slice${slice}/bist_done u_slice${slice}/scan_out] \
        -applies_to outputs \
        -clamp_value 0 \
        -isolation_signal "isolate_north\[$slice\]" -isolation_sense high \
        -isolation_supply SS_AON \
        -location parent

    # Clamp the BIST fail flag to 1, so a slice that is off never reads as passed
    set_isolation ISO_SLICE${slice}_NORTH_HIGH -domain PD_SLICE \
        -elements [list u_slice${slice}/bist_fail] \
        -applies_to outputs \
        -clamp_value 1 \
        -isolation_signal "isolate_north\[$slice\]" -isolation_sense high \
        -isolation_supply SS_AON \
        -location parent
}

# Slice inputs need no isolation, because the top drives them from VDD
set_isolation ISO_SLICE_INPUTS -domain PD_SLICE -applies_to inputs -no_isolation

# Both rails run at the same voltage, so no level shifters
set_level_shifter LS_NONE -domain PD_SLICE -applies_to both -no_shift
