# Uses the tie-low cell of a cluster as if it were a spare. The metal ECO
# stage must stop on the tie cell.
use spare_north00_tielo
