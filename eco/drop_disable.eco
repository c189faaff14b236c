# drop disable and the settings read-back of release 1.4, on the base layers of release 1.3
# Net and cell names are those of release 1.3's final netlist (plan, section Drop disable on the base layers of
# release 1.3).

# index 11 of a counter read, low while selected: counter_read, index bits 7 and 6 as 1 and 0, then bits 5 and 4 as 1
gate settings_upper NAND3 A=_024140_ B=net1143 C=net4625 Y=eco_settings_upper_n
gate settings_select OR2 A=eco_settings_upper_n B=_024143_ Y=eco_settings_n
gate settings_drive BUF A=eco_settings_n Y=eco_settings_select_n

# drop disable, loaded with the margin and cleared by the core reset: the spare flop runs on the ungated
# clock, so a gate holds its value between threshold packets
gate disable_enable_n INV A=_027224_ Y=eco_disable_enable_n
gate disable_load NOR2 A=_000182_ B=net5027 Y=eco_disable_load
gate disable_hold AO22 A1=_027224_ A2=eco_disable_load B1=eco_disable_enable_n B2=eco_disable Y=eco_disable_next
gate disable_register DFF D=eco_disable_next QN=eco_disable_n
gate disable_true INV A=eco_disable_n Y=eco_disable

# drop decision: h5_time_ok reads as low while drop disable is set
gate time_ok_gate OR2 A=_015377_ B=eco_disable Y=eco_time_ok_n
move _054760_/A eco_time_ok_n
move remap7826/B eco_time_ok_n

# The read-back's wires to the margin registers are long, and most of these registers start a comparator path
# with little slack, so their bits reach the read-back through a buffer or an inverter pair where spares allow.
gate margin_buffer_14 BUF A=_015330_ Y=eco_margin_n_14
gate margin_buffer_3 BUF A=_015319_ Y=eco_margin_n_3
gate margin_buffer_4 BUF A=_015320_ Y=eco_margin_n_4
gate margin_buffer_7 BUF A=_015323_ Y=eco_margin_n_7
gate margin_buffer_13 BUF A=_015329_ Y=eco_margin_n_13
gate margin_buffer_15 BUF A=_015331_ Y=eco_margin_n_15
gate margin_invert_2 INV A=_015318_ Y=eco_margin_2
gate margin_restore_2 INV A=eco_margin_2 Y=eco_margin_n_2
gate margin_invert_8 INV A=_015324_ Y=eco_margin_8
gate margin_restore_8 INV A=eco_margin_8 Y=eco_margin_n_8
gate margin_invert_11 INV A=_015327_ Y=eco_margin_11
gate margin_restore_11 INV A=eco_margin_11 Y=eco_margin_n_11
gate margin_invert_5 INV A=_015321_ Y=eco_margin_5
gate margin_restore_5 INV A=eco_margin_5 Y=eco_margin_n_5

# read-back: the low-active counter term of each value bit 0 to 16 is also pulled low by the selected setting;
# the bits read straight from a margin register come first, so that they take the nearest spares
gate settings_10 AO22 A1=_037477_ A2=eco_settings_select_n B1=_037477_ B2=_015326_ Y=eco_settings_bit_10
move _072949_/C1 eco_settings_bit_10
gate settings_12 AO22 A1=_037503_ A2=eco_settings_select_n B1=_037503_ B2=_015328_ Y=eco_settings_bit_12
move _072975_/C1 eco_settings_bit_12
gate settings_9 AO22 A1=_037464_ A2=eco_settings_select_n B1=_037464_ B2=_015325_ Y=eco_settings_bit_9
move _072938_/B eco_settings_bit_9
gate settings_1 AO22 A1=_037363_ A2=eco_settings_select_n B1=_037363_ B2=_015317_ Y=eco_settings_bit_1
move _072835_/C1 eco_settings_bit_1
gate settings_6 AO22 A1=_037428_ A2=eco_settings_select_n B1=_037428_ B2=_015322_ Y=eco_settings_bit_6
move _072900_/C1 eco_settings_bit_6
gate settings_0 AO22 A1=_037350_ A2=eco_settings_select_n B1=_037350_ B2=_015316_ Y=eco_settings_bit_0
move _072822_/C1 eco_settings_bit_0
gate settings_13 AO22 A1=_037516_ A2=eco_settings_select_n B1=_037516_ B2=eco_margin_n_13 Y=eco_settings_bit_13
move _072988_/C1 eco_settings_bit_13
gate settings_15 AO22 A1=_037542_ A2=eco_settings_select_n B1=_037542_ B2=eco_margin_n_15 Y=eco_settings_bit_15
move _073014_/C1 eco_settings_bit_15
gate settings_14 AO22 A1=_037529_ A2=eco_settings_select_n B1=_037529_ B2=eco_margin_n_14 Y=eco_settings_bit_14
move rebuffer3040/A eco_settings_bit_14
gate settings_3 AO22 A1=_037389_ A2=eco_settings_select_n B1=_037389_ B2=eco_margin_n_3 Y=eco_settings_bit_3
move _072861_/C1 eco_settings_bit_3
gate settings_4 AO22 A1=_037402_ A2=eco_settings_select_n B1=_037402_ B2=eco_margin_n_4 Y=eco_settings_bit_4
move _072874_/C1 eco_settings_bit_4
gate settings_7 AO22 A1=_037441_ A2=eco_settings_select_n B1=_037441_ B2=eco_margin_n_7 Y=eco_settings_bit_7
move _072913_/C1 eco_settings_bit_7
gate settings_2 AO22 A1=_037376_ A2=eco_settings_select_n B1=_037376_ B2=eco_margin_n_2 Y=eco_settings_bit_2
move _072848_/C1 eco_settings_bit_2
gate settings_8 AO22 A1=_037454_ A2=eco_settings_select_n B1=_037454_ B2=eco_margin_n_8 Y=eco_settings_bit_8
move _072926_/C1 eco_settings_bit_8
gate settings_11 AO22 A1=_037490_ A2=eco_settings_select_n B1=_037490_ B2=eco_margin_n_11 Y=eco_settings_bit_11
move _072962_/C1 eco_settings_bit_11
gate settings_5 AO22 A1=_037415_ A2=eco_settings_select_n B1=_037415_ B2=eco_margin_n_5 Y=eco_settings_bit_5
move _072887_/C1 eco_settings_bit_5
gate settings_16 AO22 A1=net3009 A2=eco_settings_select_n B1=net3009 B2=eco_disable_n Y=eco_settings_bit_16
move rebuffer10139/A eco_settings_bit_16
