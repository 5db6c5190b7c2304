# ------------------------------------------------------------------------------
# spare_plan.tcl
# Content, spacing and reach of the spare-cell groups
# ------------------------------------------------------------------------------

# Kind, master and count of each group member
set spare_content {
    flop  SDFHx1_ASAP7_75t_L  2
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    bufx4 BUFx4f_ASAP7_75t_L  1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xnor2 XNOR2x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
}
# The tie cells are RVT, since the flow's tie repair takes every LVT tie cell
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_loads  12

# Grid pitch and insertion reach in dbu; the check's bound in um allows the
# legalizer's moves on top of the insertion reach
set spare_pitch       24000
set spare_reach       18000
set spare_check_reach 20.0
