# frequency taps, covariance lags and solver order
TAPS = 3
