# The core pops the plane FIFOs while the fabric side flushes their pointers
s/\.read_enable (core_ready),/.read_enable (1'b1),/
