# ==========================================================================
# eco_pack_tb.sed : packer unit testbench for the ECO 1.1 packer
# ==========================================================================

# The ECO packer has an input queue_occupied, which the testbench's
# implicit port list must find. Each bit is driven from the testbench's
# own queue models: a header class holds words in its head or backlog, and
# the data queue holds complete lines, claimed chunks or window chunks.
/^    logic \[11:0\]   dq_lines = '0;/a\
    logic [5:0]    queue_occupied = '0;
/^            hd_count\[4\*c +: 4\] <= 4'(count\[c\]);/a\
            queue_occupied[c] <= count[c] != 0 || backlog_head[c] != backlog_tail[c];
/^        dq_win_count   <= /a\
        queue_occupied[5] <= complete_head[0] != complete_tail[0] || complete_head[1] != complete_tail[1]\
                          || claimed.size() != 0 || window.size() != 0;
