+test=drain
