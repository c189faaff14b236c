--timescale 1ns/1ps
rtl/rxa_heap_less.sv
rtl/rxa_heap_level.sv
rtl/rxa_heap_tail.sv
rtl/rxa_heap.sv
rtl/rxa_clock_gate.sv
rtl/rxa_sram_2p32x46.sv
rtl/rxa_sram_2p64x64.sv
models/fakeregfile_32x46.v
models/fakeregfile_64x64.v
models/ICGx1_ASAP7_75t_R.v
tb/heap/rxa_heap_tb.sv
