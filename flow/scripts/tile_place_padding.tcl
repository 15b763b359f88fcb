# The sequencer's wide AO and OA gates packed at the placer's density along the west edge, and
# M3 ran a track short beside the M5 strap pairs there. A site of padding each side spreads them
# over the room that the iterative unit's fence leaves.
# The padding holds in global placement only, since every stage reads the database afresh.
# Legalization moves the cells little and keeps most of the gaps.
set_placement_padding -left 1 -right 1 -instances [get_cells -hierarchical u_seq/*]
