"""Reference model of Hylia-DRN."""
