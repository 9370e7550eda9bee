.. ----------------------------------------------------------------------
.. 2026-12-21-route-macro-pins.rst
.. Router violations at the data macros' first pin
.. ----------------------------------------------------------------------

=========================================
Run record: router stuck at macro corners
=========================================

The first detailed route of the three-lane design stopped after 12
rounds with 14 violations and the router's verdict that the layout does
not close. Global routing had no overflow (tightest gcell 104% of what
detailed routing can fill, 0.1% of the die above 100%), so congestion
was not the cause.

All 14 violations lay at one place in each bank column, where the data
macro sits on its tag macro:

::

    violation type: Metal Spacing
        srcs: net:_022608_ inst:u_frontend.g_bank\[0\].u_channel.u_tag_ram.u_macro
        bbox = (31.7650, 78.7680) - (31.8000, 78.8160) on Layer M4
    violation type: Short
        srcs: net:_022608_ inst:u_frontend.g_bank\[0\].u_channel.u_row_ram.u_macro
        bbox = (31.7650, 78.8160) - (31.8000, 78.8400) on Layer M4

Net ``_022608_`` is ``rd_out[0]`` of the data macro. Its M4 pin lies 48
nm above the macro's south edge, and the tag macro's M4 obstruction and
supply bar begin right below that edge. Every way into the pin is then
too close to the tag macro or runs into the data macro's own
obstruction. Two trial routes of these 8 nets alone, one with vias
allowed inside the pins on M4 and M5, ended with the same 14.

The tag macro now stands 0.27 um (one row) below its data macro. A
trial of the whole flow from the floorplan with that gap routed with no
violation after 9 rounds, and every later run has done the same.

========================  =============  =============
Figure                    Abutting       0.27 um gap
========================  =============  =============
Router violations         14             0
Rounds                    12 (stopped)   9
Global route wire (um)    1,076,857      1,095,602
========================  =============  =============

The floorplan check first required each tag macro to touch its data
macro and reported 9 misses (8 columns and the pairing). It now holds
each column to the gap of the flow's settings, and passes on the
placed design of run 10.
