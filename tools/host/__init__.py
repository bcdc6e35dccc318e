"""Host tools for the correlator board."""
