# inputs of one gate on one net are timed one by one, as sign-off times them
set_joint_inputs 0
