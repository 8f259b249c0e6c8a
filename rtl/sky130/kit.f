rtl/sky130/puffin_clock_gate.v
rtl/sky130/puffin_mem_top.v
rtl/sky130/puffin_mem_fifo.v
rtl/sky130/puffin_mem_flag.v
rtl/sky130/puffin_revision.v
