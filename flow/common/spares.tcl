# =============================================================================
# spares.tcl : cell mix of one spare-cell cluster
# =============================================================================
set spare_mix  {DFFHQNx1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1}
set spare_ties {TIELOx1_ASAP7_75t_R 2 TIEHIx1_ASAP7_75t_R 1}
