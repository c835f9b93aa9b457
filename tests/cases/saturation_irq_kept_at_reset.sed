# file core_regs.sv
# tests host_resets
# The interrupt register keeps its value through an hclk reset.
s/^      irq        <= 1'b0;$/      irq        <= irq;/
