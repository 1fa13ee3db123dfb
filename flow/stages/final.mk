# Finishing settings

# The SRAM views are abstracts with no layout, so the GDS merge leaves them empty.
export GDS_ALLOW_EMPTY = fakeram.*
