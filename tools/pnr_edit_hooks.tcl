# routing of small edits on a routed layout, under names that the flow's scripts use

# opens the edit session, before the first edit
proc begin_edits {} {
    follow_edits
}

# places the cells that changed and routes the nets that changed, detailed route and extraction included;
# returns a dict of overflow, edges, violations, setup, hold and tns
proc route_edits {route_args} {
    return [follow_edits -detailed -route_args $route_args]
}
