# new registers are scan flops, as every register of the frozen top
set scan_flop_master SDFHx1_ASAP7_75t_R

# placement of the new cells: rounds of moving each gate to the mean of its neighbours, counting only
# nets of up to this many pins, then legalizing with the fillers within this many um of them removed
set place_rounds 8
set place_fanout 24
set filler_window 4.0
# hold repair gets room within this many um of the new cells and the rewired registers
set repair_window 10.0
