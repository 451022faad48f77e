# Cell choice, shared by synthesis and layout

# LVT is the base Vt with SLVT allowed. RVT is read for the port drivers that the SDC names and is kept out of the
# netlist, which leaves RVT to the leakage ECO.
ASAP7_USE_VT = LVT SLVT RVT

# DFFHQx4 has no scan twin, SDFL and ICG cells are not inferred, and the platform's own exclusions stay.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG* *_ASAP7_75t_R
