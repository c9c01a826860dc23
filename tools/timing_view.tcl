# laypnr times the inputs of a cell that share one net as switching together,
# OpenSTA times them one by one. The chip reads the top's timing view in
# OpenSTA, so the view is written as it times: on run r29, 13 hold arcs of
# ahb_hwdata at SS and 14 at FF were up to 19.7 ps pessimistic otherwise.
set_joint_inputs 0
