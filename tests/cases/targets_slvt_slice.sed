# Turns every RVT cell of the slice into its SLVT twin, a layout that the
# target check must refuse on its SLVT share.
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
