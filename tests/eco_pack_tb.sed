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

# The record and the local copy are nine bits with a sign a class
s/^    logic \[39:0\]   cr_record = '0;$/    logic [44:0]   cr_record = '0;/
s/^        for (int c = 0; c < 5; c++) cr_record\[8\*c +: 8\] <= 8'(record\[c\]);$/        for (int c = 0; c < 5; c++) cr_record[9*c +: 9] <= 9'(record[c]);/
s/^                if (dut\.credit\[8\*c +: 8\] != cr_record\[8\*c +: 8\]) begin$/                if (dut.credit[9*c +: 9] != cr_record[9*c +: 9]) begin/
s/^                                   c, dut\.credit\[8\*c +: 8\], cr_record\[8\*c +: 8\]));$/                                   c, $signed(dut.credit[9*c +: 9]), $signed(cr_record[9*c +: 9])));/
