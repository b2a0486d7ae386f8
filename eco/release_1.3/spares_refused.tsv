# Spares of the spare top that the release 1.3 mapping must not take
# Each is a spare whose new pins the route reached only with a rule fault
# that no route on M2 and M3 could mend, because the held wires leave its
# pins one way out. The reason gives the joined layout's violation.
spare_g01_oai21	B and Y take two nets and both land on M2 at y 143.487 um, 26 nm apart end to end (31 nm needed): Y has no other way out past the held M3 at x 38.565 and 38.601 um
spare_g19_oai21	two inputs take two nets and both land on M2 at y 144.297 um, 26 nm apart end to end (31 nm needed): net457 holds the only other track over the pins
spare_g29_oai21	A2 and B take two nets and both land on M2 at y 144.333 um, 26 nm apart end to end (31 nm needed): held wires take the other tracks over B
