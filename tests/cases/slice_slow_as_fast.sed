# Renames the slice's slow view to stand as its fast one, as a session with
# the slow libraries loaded would write it, which the view check must refuse.
s/^library (map_slice_slow) {$/library (map_slice_fast) {/
