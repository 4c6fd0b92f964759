# Tie the asynchronous reset of the clk_cfg reset synchronizer inactive
/u_rst_sync_cfg\/stage[12]_q/,/;/ s/\.RESETN([^)]*)/.RESETN(1'b1)/
