# Idle window with every net stopped, as if the clocks did not run
s/\(TC [0-9]+\)/(TC 0)/
