# IRQ_STATUS without its reset
s/irq_status <= '0;/irq_status <= irq_status;/
