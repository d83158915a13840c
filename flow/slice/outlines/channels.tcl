# Outline attempt: both RAM channels narrowed, in proportion to their
# vertical track use on the signed-off outline's global routes (M3 and M5
# together, 58% west and 81% east). The height and the rest of the
# arrangement stay, so the width alone takes the 56% outline.
set slice_outline {97.524 113.400}
set west_channel_share [expr {12.787 / (97.524 - 4 * 16.72)}]
