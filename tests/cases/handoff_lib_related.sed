# ==========================================================================
# handoff_lib_related.sed : always-on port related to the switched supply
# ==========================================================================

/^    pin("scan_in\[0\]") {$/,/related_power_pin/s/"VDD"/"VDD_SW"/
