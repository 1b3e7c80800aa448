# Setup repair of the ECO's new logic with laypnr's own options: no change to the clock tree
# (-skip_last_gasp), and only sizing, pin swaps and buffers, since a rebuilt cone would reach into
# the released logic
repair_timing -setup -setup_margin $::eco_setup_margin -skip_last_gasp -sequence {size swap buffer unbuffer}
