s/^      hold_count <= '0;$/      hold_count <= 6'd1;/
