# Router settings of the top, read by the routing stage behind read_db

# No edge cures against switching neighbours: no limit asks for them, and the kit's slew limit
# holds without them. The setting is kept in the database for the stages that follow.
set_signoff_parts -noise_cures 0
