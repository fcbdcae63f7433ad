# Spare cell settings of both levels

# Clusters reach every logic cell within 18 um (x plus y), 2 um inside the 20 um rule for the
# legalizer's moves
set SPARE_REACH 18.0

# Cluster contents, in RVT, each flop on a chain and each input tied low
set SPARE_FLAVOR R
set SPARE_FULL_GATES {INVx1 1 INVx4 1 BUFx2 1 BUFx4 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 XOR2x1 1 XNOR2x1 1
  AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1}
set SPARE_REDUCED_GATES {INVx1 1 BUFx2 1 NAND2x1 1 NOR2x1 1}
set SPARE_FLOP SDFHx1
set SPARE_FLOPS 1
set SPARE_TIE TIELOx1
set SPARE_TIE_LOADS 16
set SPARE_CLUSTER_WIDTH 4.32
set SPARE_CLOCK clk
