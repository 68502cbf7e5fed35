# Match lane partition, settings of the routed ECO

# The segment step misses at SS on the routed lane by 77 to 93 ps, where the
# tree stage had passed. Cells on its paths, flops included, move to a
# faster threshold flavour until every path end has 5 ps to spare. The late
# rounds take a few cells each and still gain 1 to 3 ps a round.
set eco_setup_swap_rounds 24
set eco_setup_target 5.0

# NOT LIKE in the second stepping puts a spare XOR ahead of the three
# registers that take the row's decision. The XOR costs up to 75 ps, and
# each register keeps 90 ps for it.
set eco_setup_reserve {
    res_match*/D 90.0
    u_results.stage_match*/D 90.0
    stat_match*/D 90.0
}

# Free spare XOR and XNOR gates take SLVT for the same change
set eco_fast_spares {XOR2xp5 XNOR2xp5}

# A spare flop joins the nearest free-running leaf, which can lie 40 um away,
# and its clock pin then sees about the specification's 60 ps of slew at TT.
# A clock buffer whose clock pins see more than 58.5 ps at TT on the
# extracted design takes a stronger master, a faster threshold flavour of
# its own size first, which keeps its outline and wires. A larger size is
# placed and routed by the ECO; the ECO's other repairs stay out of the lane.
set eco_clock_slew_limit 58.5

# A clean build of the lane, whose tree differs from run to run at 6
# threads, left five pins at 320.6 to 321.1 ps of slew at FF after the setup
# swaps, each behind an SLVT driver. Such a driver takes the next larger
# drive, placed and routed by the ECO.
set eco_upsize_slew_drivers 1
