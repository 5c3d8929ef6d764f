# ==========================================================================
# eco_mode_drain_idle.sed : ECO 1.1 mode controller with only queue terms
# ==========================================================================

# The credit condition and the packer's flit and pipeline terms are taken
# out, as mode_drain_idle.sed does for release 1.0. The whole occupancy of
# every queue (queue_occupied) still holds the change.
s/ && eg_idle && at_limit;/ \&\& eg_idle;/
/wire   flow_idle = /,/!next_valid;/c\
    wire   flow_idle = hd_count == 20'd0 \&\& dq_lines == 12'd0 \&\& dq_win_count == 2'd0;
