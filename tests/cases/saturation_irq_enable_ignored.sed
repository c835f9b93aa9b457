# file core_regs.sv
# tests map_forward host_resets
# IRQ_ENABLE[4] no longer routes STATUS[4] to the interrupt.
s/^      irq    <= |(status & irq_enable);$/      irq    <= |(status \& irq_enable \& 10'h3EF);/
