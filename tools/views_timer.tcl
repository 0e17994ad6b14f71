# timer settings of the session that writes the hand-off timing models
# (flow/views.tcl sources this file, named by VIEW_TIMER_TCL)

# laypnr times the inputs of one gate that carry one signal as switching
# together, by default, which shortens such an arc's early delay. In the
# 128-bit RAM part, the earliest path from m_axi_fs_arready runs through the
# AO331x1 ahead of u_patch_fetch.address_high[6], whose A1 and B1 share a net:
# at SS laypnr had it reach the cell's output at 104.9 ps, where OpenSTA, the
# timer of the sign-off command and of flat timing, has 120.0 ps. A model
# written so asks more hold at that input than the block's sign-off does. With
# each input timed on its own, as sign-off times them, laypnr gives 120.0 ps.
set_joint_inputs 0
