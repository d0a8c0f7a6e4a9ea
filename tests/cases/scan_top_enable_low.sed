# The top's core_reset register sees scan_en low, so it takes its functional input during shift.
/ core_reset_reg (/,/;$/s/\.SE([^)]*)/.SE(1'b0)/
