# Slice signals allowed up to M6
SLICE_MAX_LAYER := M6
