# exercise of the antenna mending alone, never signed off: one net of two
# spare inverter inputs in clusters c00 and c03, about 775 um apart, with no
# driver, so that nothing but a spare diode can protect the gates
net trial_antenna
connect spare_c00_inv_2_0 A trial_antenna
connect spare_c03_inv_2_0 A trial_antenna
