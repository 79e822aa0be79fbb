# Coefficient macro moved into the notch
set coef0_place {0.8 0.7 R0}
