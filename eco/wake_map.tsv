# Sequencer wake on spare cells
#
# fifo_wake = fifo_busy & ~coef_body, with coef_body = forward & (remaining > 2). The scan flops
# give QN only, so the decode below works on the inverted count: the packet tail (remaining of
# 2 or less) is every QN of bits 7 to 2 high and not both bits 1 and 0 set. The decode stands in
# the grid clusters beside the packet decoder, and the last gate beside the OR4 that feeds the
# sequencer branch's enable flop, so one wire crosses between them.
#
# cell: spare:CLUSTER.TYPE, register:NAME (the flop of that RTL register) or driver:NAME/PIN
# (the cell that drives that register pin). net: new:NAME or CELL/PIN (the net on that pin in
# the base). check: fanin:NAME, a register that must be in the fan-in of the net that the pin
# joins, or leaves when it is a pin of an existing cell.
cell	pin	net	check

# upper count bits all clear
spare:g02_02.and2	A	register:u_parse.remaining[7]/QN
spare:g02_02.and2	B	register:u_parse.remaining[6]/QN
spare:g02_02.and2	Y	new:eco_wake_upper
spare:g02_03.and2	A	register:u_parse.remaining[5]/QN
spare:g02_03.and2	B	register:u_parse.remaining[4]/QN
spare:g02_03.and2	Y	new:eco_wake_middle
spare:g02_02.nand2	A	new:eco_wake_upper
spare:g02_02.nand2	B	new:eco_wake_middle
spare:g02_02.nand2	Y	new:eco_wake_upper_n

# lower count bits at 2 or less
spare:g01_02.and2	A	register:u_parse.remaining[3]/QN
spare:g01_02.and2	B	register:u_parse.remaining[2]/QN
spare:g01_02.and2	Y	new:eco_wake_lower
spare:g02_02.oai21	A1	register:u_parse.remaining[1]/QN
spare:g02_02.oai21	A2	register:u_parse.remaining[0]/QN
spare:g02_02.oai21	B	new:eco_wake_lower
spare:g02_02.oai21	Y	new:eco_wake_lower_n

# packet tail or no forwarded packet
spare:g02_02.nor2	A	new:eco_wake_upper_n
spare:g02_02.nor2	B	new:eco_wake_lower_n
spare:g02_02.nor2	Y	new:eco_wake_tail
spare:g02_02.or2	A	register:u_parse.forward/QN
spare:g02_02.or2	B	new:eco_wake_tail
spare:g02_02.or2	Y	new:eco_wake_open

# FIFO term of the sequencer wake, moved off the FIFO busy net
spare:g06_04.and2	A	driver:u_branch_seq.open_q/D/A	fanin:u_afifo.out_valid
spare:g06_04.and2	B	new:eco_wake_open
spare:g06_04.and2	Y	new:eco_wake_fifo
driver:u_branch_seq.open_q/D	A	new:eco_wake_fifo	fanin:u_afifo.out_valid
