# compare of two six-bit header fields at one spot by the west edge, which needs more XNOR2 spares
# than lie within the reach there: the stage must refuse it
gate match_0 XNOR2 A=hdr_data[205] B=hdr_data[211] Y=eco_match_0
gate match_1 XNOR2 A=hdr_data[206] B=hdr_data[212] Y=eco_match_1
gate match_2 XNOR2 A=hdr_data[207] B=hdr_data[213] Y=eco_match_2
gate match_3 XNOR2 A=hdr_data[208] B=hdr_data[214] Y=eco_match_3
gate match_4 XNOR2 A=hdr_data[209] B=hdr_data[215] Y=eco_match_4
gate match_5 XNOR2 A=hdr_data[210] B=hdr_data[216] Y=eco_match_5
