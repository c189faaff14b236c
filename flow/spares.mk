# Spare cells for metal-only changes (plan, section Spare cells and metal-only changes): complete
# clusters on a grid of at most SPARE_PITCH um, each row point within SPARE_REACH um of a cluster's
# centre, none within SPARE_MACRO_KEEPOUT um of a macro; each tie-low cell holds at most
# SPARE_TIE_FANOUT pins. Function and drive of each cell kind, and their count in a cluster.
export SPARE_PITCH = 20
export SPARE_REACH = 20
export SPARE_MACRO_KEEPOUT = 3
export SPARE_ROWS = 2
export SPARE_TIE_FANOUT = 16
export SPARE_CLUSTER = INVx2:2 BUFx4:1 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 XNOR2x1:1 AOI21x1:1 OAI21x1:1 \
  NAND3x1:1 AO22x1:8 SDFHx1:1 TIEHIx1:1
