rtl/ihp/puffin_clock_gate.v
rtl/ihp/puffin_mem_top.v
rtl/ihp/puffin_mem_fifo.v
rtl/ihp/puffin_mem_flag.v
rtl/ihp/puffin_revision.v
