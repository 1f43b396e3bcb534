# Drops rsp1_valid from the top's abstract, which the view check must refuse.
/^  PIN rsp1_valid$/,/^  END rsp1_valid$/d
