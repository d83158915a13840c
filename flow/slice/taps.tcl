# Slice well taps

source flow/slice/kit.tcl
source flow/slice/settings.tcl

read_db build/srt_slice/1_floorplan.odb

# Rows stop one halo short of each macro. A row piece too short for a tap
# is dropped, so no cell can land out of reach of one.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db build/srt_slice/2_taps.odb
write_def build/srt_slice/2_taps.def
