# Own checks of the routed levels: timing across the hierarchy, clock trees, cell shares and floorplan
