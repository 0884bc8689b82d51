# Turns every standard cell into its SLVT flavour.
s/_ASAP7_75t_[LR]\([ (]\)/_ASAP7_75t_SL\1/g
