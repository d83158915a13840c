# Outline attempt: the ring pins on M4 and M2, which takes their band from
# 28.2 to 22.26 um at the signed-off width. The RAMs and regfiles keep their
# places, and the outline loses its height above the RAMs.
set slice_outline {102.924 107.460}
set ring_pin_band 22.0
set pin_layer_horizontal {M4 M2}
