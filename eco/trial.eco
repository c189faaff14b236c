# trial of the spare cells: two changes that keep the function

# inverter pair on _000335_, from u_admission.op_payload[4][15] to its one logic load
gate pair_first INV A=_000335_ Y=eco_pair_middle
gate pair_second INV A=eco_pair_middle Y=eco_pair_out
move _066544_/A eco_pair_out

# buffer for the logic loads of _010414_, from u_heap.u_tail.upper_written_value[10]
gate far_buffer BUF A=_010414_ Y=eco_far_loads
move _060141_/A2 eco_far_loads
move _060140_/A eco_far_loads
