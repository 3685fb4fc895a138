# The router times the inputs of a gate that carry one signal as switching
# together, and the timer of sign-off times them one by one. The models are
# written the second way, so that they agree with the flat timing of the
# block: with joint inputs the checks of die1_ready came out 4 to 5 ps more
# pessimistic than flat timing at SS.
set_joint_inputs 0
puts "Views: inputs of a gate timed one by one"
