s/\.Y(irq)/.Y(irq_cut)/
