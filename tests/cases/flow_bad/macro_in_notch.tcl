# Coefficient macro moved into the notch, 20 um north-east of the inner corner
set coef0_place {20.0 20.0 R0}
