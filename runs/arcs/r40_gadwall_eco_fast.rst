No arc moved by more than 50 ps at the fast corner (arcs: 2868 before, 2868 after, 0 only before, 0 only after).
