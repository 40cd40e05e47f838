rtl/matcher/control_copy.sv
rtl/matcher/word_corrector.sv
rtl/matcher/window_ram.sv
rtl/matcher/window_bank.sv
rtl/matcher/adder_tree.sv
rtl/matcher/subpixel_refine.sv
rtl/matcher/block_matcher.sv
