# Shift constraints with the hold of scan_en cut at the apb_clk flops, as a clock-wide cut
# from clk into apb_clk did when scan_en was timed on clk alone
source constraints/srt_shift.sdc
set_false_path -hold -from [get_ports scan_en] -to [get_clocks apb_clk]
