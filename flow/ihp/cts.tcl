# the tree's legalisation moved 1,394 cells more than 20 um at the band's density of 80 to 87%
# (run r27): the detailed placement optimiser follows it, ahead of timing repair
set flow_improve_placement 1
