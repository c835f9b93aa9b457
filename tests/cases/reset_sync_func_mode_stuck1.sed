/u_func_mode (/{n;s/\.A (scan_mode)/.A (1'b0)/;}
