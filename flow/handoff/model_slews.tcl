# Slews of the top's timing models

# Slew range at the data inputs in ps, for each corner: hold is measured at
# the bottom and setup at the top, which every model states as
# max_transition on its data inputs. The range holds the slew that the
# port budgets' BUFx2_ASAP7_75t_R gives at every data input of the block.
set model_slew_range {slow {7 30} typical {4 25} fast {3 20}}
# Slew at clk and axi_clk in ps, at which the models are written, and the
# limit stated on both pins
set model_clock_slew {slow {20 30} typical {16 25} fast {14 25}}
