# ==========================================================================
# handoff_lib_supplies.sed : timing model with two supply faults
# ==========================================================================

# no related power on tx_sof
/^    pin("tx_sof") {$/,/related_power_pin/{/related_power_pin/d}

# no VDD_SW supply pin
/^    pg_pin("VDD_SW") {$/,/^    }$/d
