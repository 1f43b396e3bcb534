# Widens the top's abstract to 300 um, beyond its die, which the view check
# must refuse.
s/^  SIZE [0-9.]* BY /  SIZE 300 BY /
