# SPARE PLAN OF THE SIX-BANK DERIVATIVE
# The slice's 19 um channels get two clusters each, at a quarter and three
# quarters of the row's height: with one at mid-height their far corners
# lay 20.2 um from a tie (run b6_slice_a). The top's control clusters span
# the north band over the index units, descriptor table, issue unit and
# merges as placed in the 260 um top (56 to 188 um in run b6_top_a), and
# the spine's clusters are spread up to the slices' top edge, since pair 0's
# station cells lay 27.8 um from a spare with release 1.3's 20 um steps.
set channel_clusters 2
set control_span {50.0 195.0}
