# Cuts the top's typical view short inside its cell, a file that the view
# check must fail to read.
7000q
