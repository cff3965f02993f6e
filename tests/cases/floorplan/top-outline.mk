# Spine widened past the plan
TOP_SPINE_WIDTH := 40
