/^    pin("start") {$/a\
      direction input ;
