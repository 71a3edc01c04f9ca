"""Rate-matching reference model."""
