# laypnr repairs nets into and over hardened blocks for crosstalk, which no
# limit of the project asks for. At the top that took 5,350 buffers after
# global routing and crowded the middle channel, so those cures are off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
