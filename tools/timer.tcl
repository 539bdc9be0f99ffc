# Timer settings of the project's own checks

# Time each input of a gate alone
# laypnr's default counts two inputs that switch together as slowing the gate, which sign-off's
# timer does not; the flat check reads both levels as their sign-off does.
set_joint_inputs 0
