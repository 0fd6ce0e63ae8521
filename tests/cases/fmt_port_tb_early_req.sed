# deliberate test bug: the requester drops cfg_req one cycle after raising it, before cfg_ack is seen
/^    cfg_req = 1'b1;$/a\
    @(posedge core_clk);\
    #(DRIVE_DELAY);\
    cfg_req = 1'b0;
