# SPARE PLAN OF THE SIX-BANK DERIVATIVE
# The slice's 19 um channels get two clusters each, at a quarter and three
# quarters of the row's height: with one at mid-height their far corners
# lay 20.2 um from a tie (run b6_first). The top's control clusters span
# the north band over the index units, descriptor table, issue unit and
# merges as placed in the 260 um top, and the spine's clusters reach the
# top edge of pair 0, whose station cells were 27.8 um from a spare with
# the 20 um steps of release 1.3.
set channel_clusters 2
set control_span {50.0 195.0}
set spine_to_top 1
