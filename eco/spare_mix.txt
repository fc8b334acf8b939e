# spare cells of a group: master, count, groups that carry it, level of the tie on its inputs
# every: each group; late: groups in the west band and beside the register block
SDFHx1_ASAP7_75t_L     2  every  low
INVx2_ASAP7_75t_L      2  every  low
BUFx4_ASAP7_75t_L      1  every  low
HB1xp67_ASAP7_75t_L    1  every  high
NAND2x1_ASAP7_75t_L    2  every  high
NOR2x1_ASAP7_75t_L     2  every  low
AOI22x1_ASAP7_75t_L    1  every  high
OAI22x1_ASAP7_75t_L    1  every  high
AO221x1_ASAP7_75t_L    1  every  high
XOR2x1_ASAP7_75t_L     1  every  low
SDFHx2_ASAP7_75t_SL    1  late   low
HB1xp67_ASAP7_75t_L    1  late   high
NOR2x2_ASAP7_75t_SL    2  late   low
INVx2_ASAP7_75t_SL     2  late   high
AO221x2_ASAP7_75t_SL   2  late   high
BUFx4_ASAP7_75t_SL     1  late   high
TIELOx1_ASAP7_75t_L    1  every  -
TIEHIx1_ASAP7_75t_L    1  every  -
