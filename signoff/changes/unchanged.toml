# A level that a change in metal leaves as the base's: make metal-change finds
# its final DEF equal to the base's, so a [frozen] table has nothing to judge
