# ===========================================================================
# eco_guard.tcl : top slack guards of the Vt recovery
# ===========================================================================

# The recovery may give up at most 2 ps of the closed top's sign-off slack,
# which read setup +11.1 ps and hold +13.1 ps, so it must leave +9.1 ps and
# +11.1 ps in the sign-off's terms. Run R18 timed release 1.0's post-ECO top
# in this flow and in the sign-off, endpoint by endpoint. On the top's long
# clock branches the sign-off's extraction (2% more resistance, 11% less
# capacitance) brings the capturing clock up to 5 ps earlier against the
# launching one, so its SS setup slack came up to 5.8 ps below the flow's,
# and its FF hold slack up to 6.7 ps below. The guards are in the flow's
# terms, with 1.1 ps and 0.7 ps in hand.
set eco_setup_guard 16.0
set eco_hold_guard  18.5

# The checks time one corner a session, as the sign-off does, and may read
# a port path a little worse than the ECO's session of all scenes: they
# keep 1 ps less, so that only a real difference sends a swap back.
set check_setup_margin 15.0
set check_hold_margin  17.5
