"""WLEQ cluster reference model."""
