"""Reference model of the bilimbi-gtc transmission convergence core."""
