# A floorplan target of 70%, more than 5 points above the placed tile's 64%
set utilization 0.70
set place_density 0.70
