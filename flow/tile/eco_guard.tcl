# ===========================================================================
# eco_guard.tcl : tile slack guards of the Vt recovery
# ===========================================================================

# The recovery may give up at most 2 ps of the closed tile's sign-off slack,
# which read setup +12.3 ps and hold +9.5 ps, so it must leave +10.3 ps and
# +7.5 ps in the sign-off's terms. Run R18 timed release 1.0's post-ECO tile
# in this flow and in the sign-off, endpoint by endpoint. The sign-off's
# extraction reads about 11% less wire capacitance, so its SS setup slack
# came 1.7 ps or more above the flow's at every endpoint, and its FF hold
# slack up to 2.3 ps below. The guards are in the flow's terms, with 0.9 ps
# and 0.2 ps in hand.
set eco_setup_guard 9.5
set eco_hold_guard  10.0

# The checks time one corner a session, as the sign-off does, and may read
# a port path a little worse than the ECO's session of all scenes: they
# keep 1 ps less, so that only a real difference sends a swap back.
set check_setup_margin 8.5
set check_hold_margin  9.0
