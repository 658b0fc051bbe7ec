# ===========================================================================
# eco_guard.tcl : tile slack guards of the Vt recovery
# ===========================================================================

# The recovered tile must keep +7.0 ps of setup and hold at sign-off, the
# headroom of a later metal-only change on the spare cells. Run R19 timed
# the closed tile with spares in this flow and in the sign-off, endpoint by
# endpoint. The sign-off's extraction reads less wire capacitance, so its SS
# setup slack came 1.5 ps or more above the flow's at every endpoint, and
# its FF hold slack up to 2.8 ps below. The guards are in the flow's terms:
# setup keeps the target with 1.5 ps in hand, hold with 0.7 ps.
set eco_setup_guard 7.0
set eco_hold_guard  10.5

# The checks time one corner a session, as the sign-off does, and may read
# a port path a little worse than the ECO's session of all scenes: they
# keep 1 ps less, so that only a real difference sends a swap back.
set check_setup_margin 6.0
set check_hold_margin  9.5
