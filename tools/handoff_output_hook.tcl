# Router setting for the second writing of a timing model, whose output
# arcs the model keeps

# Inputs of one gate that carry one signal are timed one by one.
set_joint_inputs 0
