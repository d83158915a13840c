# Top well taps

source flow/top/kit.tcl
source flow/top/settings.tcl

read_db build/srt/1_floorplan.odb

# Rows stop one halo short of each slice. A row piece too short for a tap
# is dropped, so no cell can land out of reach of one.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $slice_halo -halo_width_y $slice_halo

write_db build/srt/2_taps.odb
write_def build/srt/2_taps.def
